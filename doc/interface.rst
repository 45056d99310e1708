=====================
Norwood-PME interface
=====================

.. sectnum::

Ports
=====

The top module ``norwood_pme`` has one parameter, ``MIGRATIONS`` (default 16),
which sets the number of in-flight slots and must be 16, 32 or 64. Its ports
are given below by interface, in the order of the module header. All ports
are scalars or packed vectors. The derivative ``norwood_pme_m64`` has the same
ports with ``MIGRATIONS`` at 64 (see Derivative ``norwood_pme_m64``).

Clocks and resets
-----------------

The clock and reset ports are given in the following table. Each reset is
asserted asynchronously and released through a synchronizer.

==============  ===  =====  ============================================================
Port            Dir  Width  Description
==============  ===  =====  ============================================================
``mclk``        in   1      main clock, 1.2 GHz (4800 grade) or 1.3 GHz (5200 grade)
``cclk``        in   1      control clock, 600 or 650 MHz, mclk / 2 in phase
``hclk``        in   1      host clock, 1.0 GHz, asynchronous
``scan_clk``    in   1      shift clock, 100 MHz
``mclk_rst_n``  in   1      mclk domain reset, active low
``cclk_rst_n``  in   1      cclk domain reset, active low
``hclk_rst_n``  in   1      hclk domain reset, active low
==============  ===  =====  ============================================================

Test
----

The scan ports are given in the following table. They are timed on scan_clk.

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
``scan_en``    in   1      shift enable, 0 in functional mode
``scan_mode``  in   1      selects scan_clk at each clock root, 0 in
                           functional mode
``scan_in``    in   8      chain inputs
``scan_out``   out  8      chain outputs, 0 in the RTL, stitched in the layout
=============  ===  =====  ==================================================

Host requests
-------------

The host request ports are given in the following table. They are timed on
hclk.

==================  ===  =====  ==================================================
Port                Dir  Width  Description
==================  ===  =====  ==================================================
``host_req_valid``  in   1      header valid
``host_req_ready``  out  1      header can be accepted
``host_req_write``  in   1      1 for a write of a full 64-byte line, 0 for a read
``host_req_tag``    in   16     host tag, carried to the tier tag
``host_req_addr``   in   46     byte address, HPN in bits 45:12, line in bits
                                11:6, bits 5:0 ignored
==================  ===  =====  ==================================================

A host write always covers the whole 64-byte line. The port has no byte
enables, and the block routes a write to an uncopied line of a migrating page
to the destination and lets the copier skip the line, so a partial write would
lose the rest of the line.

Tier ports
----------

The near and far tiers have identical ports, given in the following table
with both prefixes. They are timed on mclk.

======================================  ===  =====  ============================================
Port                                    Dir  Width  Description
======================================  ===  =====  ============================================
``near_req_valid``, ``far_req_valid``   out  1      request valid
``near_req_ready``, ``far_req_ready``   in   1      request can be accepted
``near_req_write``, ``far_req_write``   out  1      1 for a write
``near_req_addr``, ``far_req_addr``     out  34     line address {frame[27:0], line[5:0]}
``near_req_tag``, ``far_req_tag``       out  18     bits 17:16 source, bits 15:0 identifier
``near_req_wmask``, ``far_req_wmask``   out  64     byte enables, bit k enables
                                                    ``wdata[8k+7:8k]``
``near_req_wdata``, ``far_req_wdata``   out  512    write data of copy and table writes
``near_rsp_valid``, ``far_rsp_valid``   in   1      read response valid
``near_rsp_ready``, ``far_rsp_ready``   out  1      high while mclk is out of reset
``near_rsp_tag``, ``far_rsp_tag``       in   18     tag of the read
``near_rsp_data``, ``far_rsp_data``     in   512    read data
======================================  ===  =====  ============================================

Control
-------

The control port is an AXI4-Lite slave with 32-bit data and a 12-bit address,
timed on cclk. Its ports are given in the following table.

================  ===  =====  =====================================
Port              Dir  Width  Description
================  ===  =====  =====================================
``axi_awvalid``   in   1      write address valid
``axi_awready``   out  1      write address ready
``axi_awaddr``    in   12     write address
``axi_awprot``    in   3      ignored
``axi_wvalid``    in   1      write data valid
``axi_wready``    out  1      write data ready
``axi_wdata``     in   32     write data
``axi_wstrb``     in   4      byte lane enables
``axi_bvalid``    out  1      write response valid
``axi_bready``    in   1      write response ready
``axi_bresp``     out  2      write response
``axi_arvalid``   in   1      read address valid
``axi_arready``   out  1      read address ready
``axi_araddr``    in   12     read address
``axi_arprot``    in   3      ignored
``axi_rvalid``    out  1      read data valid
``axi_rready``    in   1      read data ready
``axi_rdata``     out  32     read data
``axi_rresp``     out  2      read response
================  ===  =====  =====================================

Transfers
=========

A transfer on a valid and ready pair takes place at a rising edge of its clock
at which both are high. The block's ready outputs do not depend on the valid
inputs in the same cycle, and its valid outputs do not depend on the ready
inputs. Once the block raises a valid, it holds the valid and the transfer's
other signals stable until the transfer takes place or a reset of that
interface falls. The host and the memory controllers must do the same. The
control port follows the AXI4-Lite rules. The slave performs one write (AW and
W, accepted in either order or together) and one read at a time. It can
accept one further write and one further read while the response before it
waits, and performs each once that response has been accepted. A write takes
effect at the cclk edge at which its ``axi_bvalid`` rises, and the cclk cycle
that ends at that edge is called the write's cclk cycle. A write to
``ERR_STATUS`` clears at the mclk edge in the middle of that cycle (see
Registers). A read is answered at the cclk edge at which its ``axi_rvalid``
rises, and returns the values held in the mclk cycle before that edge.

Tier requests
-------------

The block sends the six kinds of request given in the following table.

===========  ================  =====  ======  =======================  ===============  ======================
Request      Tier              write  source  Identifier               wmask            wdata
===========  ================  =====  ======  =======================  ===============  ======================
Host read    mapped tier       0      2'b00   host tag                 0                0
Host write   mapped tier       1      2'b00   host tag                 all ones         0
Copy read    source tier       0      2'b01   {9'b0, context, line}    0                0
Copy write   destination tier  1      2'b01   {9'b0, context, line}    all ones         line data
Table fetch  near              0      2'b10   {13'b0, sequence}        0                0
Table write  near              1      2'b10   0                        8 entry bytes    entry in every 64-bit
                                                                                        lane
===========  ================  =====  ======  =======================  ===============  ======================

Source 2'b11 is not used. The copy context is 0 or 1 and the line is the line
within the page. The fetch sequence is 0 after mclk reset and advances by one,
modulo 8, with each table fetch. The data of a host write is paired with the
request by its tag outside the block, and the data of a host read returns
outside the block.

Responses
---------

Only reads get responses, and the block accepts one on each tier in every
cycle while mclk is out of reset. A response is taken only when its whole
18-bit tag equals that of an outstanding read of the block on that tier,
which is a copy read or the outstanding table fetch. Any other response,
including one with source 2'b00 or 2'b11, is dropped and counted in
``DROPPED_RSP``. At most one table fetch is outstanding at a time.

Table entries
-------------

The mapping table lies in near-tier DRAM. The table line of an HPN has line
address ``TABLE_BASE + HPN[33:3]``, a 34-bit sum that wraps. Its entry is the
64-bit word at bytes 8·HPN[2:0] to 8·HPN[2:0] + 7 of the line, with the fields
given in the following table.

=======  ======================================================
Bits     Field
=======  ======================================================
63:29    0 when written by the block, ignored when read
28       tier, 0 near and 1 far
27:0     frame
=======  ======================================================

Registers
=========

The registers are 32 bits wide at word addresses. Address bits 1:0, awprot and
arprot are ignored. The register map is given in the following table. The last
column names the reset input that returns a register to its reset value (both
means either of ``mclk_rst_n`` and ``cclk_rst_n``, and none that neither of
them alone does), and bits outside the listed fields read 0. ``TABLE_BASE``
returns to 0 only when ``mclk_rst_n`` and ``cclk_rst_n`` are both low at one
rising cclk edge, where both inputs are sampled by one synchronizer: an
overlap of one cclk period or more always clears it, a shorter one clears it
if it holds a rising cclk edge, and resets that do not overlap at the pins
keep it. Every register,
``CMD_STATUS``, ``CPL_COUNT`` and the counters included, is read and written
at the edges given under Transfers. Releases 1.0 and 1.1 have the same map
without ``CACHE_ERRORS`` and ``ERR_STATUS`` bit 1. In them ``ID`` reads
0x504D_0001, offset 0x094 answers DECERR and ``ERR_STATUS`` bit 1 reads 0.
Releases 1.2 and 2.0 read 0x504D_0002 from ``ID``, and in them a write to
``CACHE_ERRORS`` changes nothing (release 2.1 made it clearable).

==========  =================  ==========  ===============  ===================================================  ======
Offset      Name               Access      Reset value      Fields                                               Cleared
==========  =================  ==========  ===============  ===================================================  ======
0x000       ``ID``             RO          0x504D_0003      constant; 0x504D_0002 in releases 1.2 and 2.0,       none
                                                            0x504D_0001 in releases 1.0 and 1.1
0x004       ``CONFIG``         RO          0x0010_0810      7:0 MIGRATIONS, 15:8 command queue depth (8),        none
                                           at 16 slots      23:16 completion queue depth (16)
0x010       ``TABLE_BASE_LO``  RW          0                31:0 line address bits 31:0 of table line 0          none
0x014       ``TABLE_BASE_HI``  RW          0                1:0 line address bits 33:32                          none
0x020       ``CMD_HPN_LO``     RW          0                31:0 HPN bits 31:0                                   cclk
0x024       ``CMD_HPN_HI``     RW          0                1:0 HPN bits 33:32                                   cclk
0x028       ``CMD_SRC``        RW          0                28 tier, 27:0 frame                                  cclk
0x02C       ``CMD_DST``        RW          0                28 tier, 27:0 frame                                  cclk
0x030       ``CMD_COOKIE``     RW          0                15:0 cookie                                          cclk
0x034       ``CMD_PUSH``       WO          none             1:0 opcode, 1 migrate, 2 table_write                 none
0x038       ``CMD_STATUS``     RO          8                3:0 free command-queue entries                       both
0x040       ``CPL_POP``        RO, pops    0                31 valid, 18:16 status, 15:0 cookie                  both
0x044       ``CPL_COUNT``      RO          0                4:0 entries in the completion queue                  both
0x048       ``ERR_STATUS``     RW1C        0                0 desc_parity, 1 cache_check                         both
0x080       ``HOST_REQS``      RO          0                31:0 host requests routed or held at L3              mclk
0x084       ``CACHE_MISSES``   RO          0                31:0 host requests placed in the miss queue          mclk
0x088       ``COMMITS``        RO          0                31:0 migrations committed                            mclk
0x08C       ``DROPPED_RSP``    RO          0                31:0 tier responses dropped                          mclk
0x090       ``ACTIVE_SLOTS``   RO          0                6:0 allocated in-flight slots                        mclk
0x094       ``CACHE_ERRORS``   RO, clear   0                15:0 single-bit events, 31:16 multi-bit events       mclk
==========  =================  ==========  ===============  ===================================================  ======

The access rules are given in the following table.

======================================  =====================================================
Access                                  Outcome
======================================  =====================================================
Write to a RW register                  byte lanes with ``wstrb`` set are written, OKAY
Write to a RO register                  ignored, OKAY
Write to ``ERR_STATUS``                 bits written 1 with ``wstrb[0]`` set are cleared, OKAY
Write to ``CACHE_ERRORS``               with ``wstrb[0]`` set both fields are cleared, whatever
                                        the data; with ``wstrb[0]`` clear nothing changes; OKAY
Read of ``CMD_PUSH``                    0, OKAY
Read of ``CPL_POP``, queue not empty    oldest completion with bit 31 set, popped, OKAY
Read of ``CPL_POP``, queue empty        0, nothing popped, OKAY
Read and write, accepted in any order   the read returns the value before every write whose
                                        ``axi_bvalid`` rises at or after the edge at which its
                                        ``axi_rvalid`` rises, but from ``ERR_STATUS`` and
                                        ``CACHE_ERRORS`` the value held in the second mclk
                                        cycle of a write whose ``axi_bvalid`` rises at that
                                        edge (see Clearing ``CACHE_ERRORS``)
Any other offset                        read returns 0, write ignored, DECERR (2'b11)
======================================  =====================================================

The 32-bit counters count up by one for each event, by two for two drops in
one cycle, and wrap at 2^32. ``HOST_REQS`` counts a host request once, when L3
decides it, which is when L3 sends it to a tier queue or holds it. It does
not count the transfer on the tier port, so it can run ahead of the
transfers, and the two totals agree once traffic stops. ``CACHE_MISSES``
counts a host request once when L3 places it in the miss queue, and not again
when it replays. A request parks there when it misses, or when an older
request of its page is still in the miss queue, whether it hits or not. A
request whose page has an in-flight slot is otherwise routed by the slot and
is not a miss.

``ERR_STATUS.desc_parity`` is set when a descriptor word read by the engine
fails its parity check (see Descriptor parity), and
``ERR_STATUS.cache_check`` by every cache check event (see Cache check
events). Both bits follow the same rules. A bit stays set until software
writes 1 to it with ``wstrb[0]`` set, or either reset clears it, and a write
of 1 to one bit leaves the other. The bits are held on mclk and read on cclk,
as the counters are. The write lasts the two mclk cycles of its cclk cycle
and clears only in the first of them. An event in that mclk cycle wins and
leaves the bit set, and an event in a later cycle sets it again, so no event
is lost.

Cache check events
------------------

Each cache word carries SEC-DED check bits, and a way whose syndrome is not
zero is treated as empty, and each read of such a way is counted. Every operation that reads the four ways at L1 can
give events, whatever its outcome. These are host requests, replays, fill
probes, ``table_write`` and ``commit``. Copier starts, ``migrate``, table fetches and
fill writes read no way. Each way of a read is judged on its own, as given in
the following table.

=================================================  =============================================
Case                                               Outcome
=================================================  =============================================
Syndrome of weight 1 or 3 (one bit in error)       one single-bit event, ``CACHE_ERRORS[15:0]``
Any other nonzero syndrome                         one multi-bit event, ``CACHE_ERRORS[31:16]``
Several failing ways in one read                   one event for each way, up to four a read
Word replaced by a cache write in the read's L2    no event
cycle
Word replaced by a cache write in the read's L3    counted, because the macro returned it
cycle
Field at 0xFFFF                                    holds 0xFFFF, the other field goes on
                                                   counting
=================================================  =============================================

A field adds the number of its events in the cycle, and a sum above 0xFFFF
gives 0xFFFF. The events of a read are registered in the cycle after its L3
cycle, so ``CACHE_ERRORS`` and ``ERR_STATUS.cache_check`` hold their new
values from the second mclk cycle after the read's L3 cycle. A clearing write
to ``ERR_STATUS`` therefore loses to the events of a read whose L3 cycle
directly precedes the write's first mclk cycle. A read samples either
register as every read does (see Transfers), so an event counted at the edge
at which its ``axi_rvalid`` rises is seen by the next read. Software clears
``CACHE_ERRORS`` by a write (see Clearing ``CACHE_ERRORS``), and
``mclk_rst_n`` returns it to 0. ``cclk_rst_n`` holds ``ERR_STATUS`` at 0 for
as long as the reset lasts and for two mclk cycles after its release, because
its mclk copy passes a two-stage synchronizer, while ``CACHE_ERRORS`` goes on
counting. An event in those two cycles is counted but sets no ``ERR_STATUS``
bit, although the AXI ready signals are already high. ``desc_parity`` has
behaved so since release 1.0.

Clearing ``CACHE_ERRORS``
-------------------------

From release 2.1, a write to ``CACHE_ERRORS`` (0x094) with ``wstrb[0]`` set
clears both fields, whatever the data and the other strobes, and answers
OKAY. A write with ``wstrb[0]`` clear changes nothing and also answers OKAY.
The write lasts the two mclk cycles of its cclk cycle. The clear is
registered in the first of them and acts at the mclk edge that ends the
second, which is the cclk edge that ends the write's cycle. Both fields are
0 after that edge, and the events registered in the write's two mclk cycles
are cleared with the count, so they are lost. Events registered from the
next mclk cycle on are counted. Events are named below by the mclk cycle in
which they are registered (the cycle after the read's L3 cycle, see Cache
check events); cycle 1 is the first mclk cycle of the write's cclk cycle,
cycle 0 the mclk cycle before it, cycle 2 the second mclk cycle of the write
and cycle 3 the first mclk cycle after it. The outcomes are given in the
following table.

=================================================  ==============================================
Case                                               Outcome
=================================================  ==============================================
Clearing write, no event in cycles 0 to 3          both fields read 0 after the write
Event registered in cycle 0                        counted before the write, then cleared by it
Event registered in cycle 1                        lost: cleared at the end of cycle 2
Event registered in cycle 2                        lost: cleared at the end of cycle 2
Event registered in cycle 3                        counted: the field holds 1 to 4 after it
A field at 0xFFFF                                  cleared like any value
One field with events, the other without           both fields are cleared
Write with ``wstrb[0]`` clear                      nothing changes, the fields go on counting
Read answered at the write's ``axi_bvalid`` edge   the read returns the value held in cycle 2,
                                                   before the clear
Read answered one cclk cycle after that edge       0 plus the events registered in cycle 3
``mclk_rst_n`` during the write                    the fields are 0 while the reset lasts and
                                                   count from 0 after it; the write still answers
                                                   OKAY, since the AXI slave is on cclk
``cclk_rst_n`` asserted during the write's cclk    the clear still takes effect, since the write
cycle                                              is already decoded, and the response is lost
                                                   with the slave's reset; ``CACHE_ERRORS`` is
                                                   otherwise not touched by ``cclk_rst_n``
``cclk_rst_n`` asserted before the write is        the write is dropped and nothing is cleared
taken
=================================================  ==============================================

The clear differs from ``ERR_STATUS``, where no event is lost, because it is
made on spare cells: the counters lie in the west pin band, beyond the reach
of every spare group, and a clear that kept the events of the clearing cycle
missed timing (specification, Release 2.1 change record). The clear is
decoded from the AXI slave's registers on cclk into an mclk register. cclk is
mclk / 2 from the same PLL with rising edges aligned, so that path is timed
as a single-cycle mclk path (integration notes, mclk and cclk phase). The AXI
slave never presents two writes in consecutive cclk cycles, because it
raises ``axi_bvalid`` after each, so the register is set in the write's
first mclk cycle alone.

Commands and completions
========================

A write to ``CMD_PUSH`` pushes {opcode, HPN, SRC, DST, COOKIE} from the command
registers into the command queue of 8 entries. The command registers keep
their values, so a following command needs only the fields that change. The
write gets SLVERR (2'b10) and pushes nothing if the queue has no free entry,
or if the opcode is 0 or 3, which includes a write with ``wstrb[0]`` clear.
The two commands are given in the following table.

=================  ========================================================  ==============================
Command            Effect                                                    Completion
=================  ========================================================  ==============================
``migrate``        copies page HPN from SRC to DST, then installs DST as     DONE once the near tier has
                   its mapping and writes its table entry                    accepted the table write of
                                                                             its commit
``migrate``,       nothing changes                                           BUSY at once
HPN has a slot
``table_write``    installs DST as the mapping of HPN, updates a cached      DONE once the near tier has
                   entry in place and writes the table entry                 accepted its table write
``table_write``,   nothing changes                                           BUSY at once
HPN has a slot
=================  ========================================================  ==============================

SRC must be the current mapping of HPN, and DST a frame that no other page
maps to. The block checks neither. ``table_write`` ignores SRC. Once a
``migrate`` has completed DONE, its source frame may be reused at once. A
completion is {valid, status, cookie}. Commands are taken in order, and
completions are posted into a completion queue of 16 entries in the order in
which they are decided. While a DONE waits for its table write, no further
command is taken. The status values are given in the
following table. Values 3 to 7 are not used.

======  ==========  ============================================================
Status  Name        Meaning
======  ==========  ============================================================
0       DONE        the command took effect
1       BUSY        the HPN had a slot, and nothing changed
2       PARITY      a ``migrate`` committed, but a descriptor word of its slot
                    failed its parity check while the slot was in use
======  ==========  ============================================================

Descriptor parity
-----------------

Each slot's descriptor is held in two words, one in each descriptor memory,
and each word carries even parity over all its bits. Every descriptor read
that the engine uses checks both words. These are the read by a host request
whose page has a slot, and the read by the copier start of the slot. The
commit takes the destination and cookie from its copy context, which took
them at the start, so its data is covered by the start's check. A failed
check sets ``ERR_STATUS.desc_parity`` and marks the slot. The block does not
correct the word, and the migration goes on as it would without the error. Its
commit writes the table entry and updates the cache as usual and posts status
PARITY in place of DONE. A marked slot is unmarked when a ``migrate`` next
allocates it. A read by a host request that reaches L3 in the cycle before the
commit's own L3 cycle still marks the slot in time for that commit.

Requests that meet
==================

The outcome wherever requests meet on one address or resource is given in the
following table. Where the table says the order is free, any order is
correct and the testbench must accept each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Host requests to one host line
     - Each goes to the frame that holds the line's newest data at its turn.
       They reach each frame in host order. Across the two frames of a
       migrating page the order is free. A read returns the data of the last
       write before it in host order.
   * - Host requests to different lines
     - The order is free, within a tier and across the two tiers.
   * - Host write to an uncopied line of a migrating page
     - The write goes to the destination and sets the line's copied bit. The
       copier skips the line.
   * - Host read or write to the line being copied
     - It waits until the destination tier has accepted the copy write of the
       line, then goes to the destination behind it. Later requests to the
       line wait behind it in host order.
   * - Host write to a line in the cycle in which the copier reaches it
     - The write goes to the destination and the copier skips the line.
   * - Host requests to a page before its ``migrate``
     - The copier reads the page only after all such requests have left their
       tier queues.
   * - Host requests and a ``table_write`` on one HPN
     - The order between the two is free. Once a request to the page has used
       the new mapping, no later request to the page uses the old one.
   * - Two ``migrate`` commands for one HPN
     - The second gets BUSY while the first has its slot, also when the two
       are back to back in the command queue.
   * - ``table_write`` for an HPN under migration
     - BUSY, and nothing changes.
   * - ``migrate`` while all slots are taken
     - It waits at the head of the command queue, and the commands behind it
       wait too.
   * - ``CMD_PUSH`` with the command queue full
     - SLVERR, and nothing is pushed.
   * - Completion queue full
     - Commands wait in the command queue and finished copies wait before
       commit. Host traffic goes on, and host requests to a finished page go
       to its destination.
   * - Miss queue or hold queue full
     - New headers and commands wait at L0, and ``host_req_ready`` falls once
       17 headers wait, 16 in the FIFO and one in its head register. No
       request is lost and the block does not deadlock.
   * - Tier request queue filling
     - While either tier queue had fewer than 6 free entries in the previous
       cycle, L0 takes no new work for either tier. Fills, copies, releases
       of held requests and tier responses go on.
   * - Tier response with an unknown tag
     - Dropped and counted in ``DROPPED_RSP``.
   * - Read of ``CPL_POP`` with the queue empty
     - 0, and nothing is popped.

All requests leave as long as each tier accepts requests again after a
finite time.

Copy requests
=============

Each tier port takes copy requests from the copier, at most one a cycle. The
copier has two copy contexts. In every cycle it offers each tier one copy
request, chosen from the requests of both contexts that go to that tier. A
copy write is chosen ahead of any copy read. When both contexts have a
request of the chosen kind for the tier, the context named by the copier's
turn bit (``turn``) goes, and the other waits.

``turn`` is 0 after mclk reset, so context 0 goes first. It changes value
after every mclk cycle in which a copy request enters the output register of
either tier port, which is the cycle before that request is first presented,
whatever the port's ``req_ready`` does. The context and the kind of the
request do not matter. A cycle in which copy requests enter the output
registers of both tiers changes it once, and a cycle in which none enters
leaves it unchanged. The one bit serves both tiers.

For example, with both contexts holding a copy write for the near tier and
``turn`` at 0, context 0's write is offered. Once it enters the output
register ``turn`` is 1, so context 1's write goes next. The bit counts cycles
in which a copy request enters an output register, not the contexts served.
When context 1 alone has a request and it enters while ``turn`` is 0,
``turn`` becomes 1, and context 1 also wins the next cycle in which both
contexts contend.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. The minimum
low time of each reset input is 20 ns, and all clocks must run during it. A
reset of one domain affects the ports as given in the following table.

==============  =============================  ===============================  ==================================
Reset low       Host port                      Tier ports                       Control port
==============  =============================  ===============================  ==================================
``mclk_rst_n``  ``host_req_ready`` low         ``req_valid`` and ``rsp_ready``  answers, ``CMD_PUSH`` gets SLVERR,
                                               low                              ``CMD_STATUS`` and ``CPL_COUNT``
                                                                                read 0
``hclk_rst_n``  ``host_req_ready`` low         run                              answers
``cclk_rst_n``  runs                           run                              every ready and valid low
==============  =============================  ===============================  ==================================

Every ready output, and the tier ports' ``req_valid``, fall as the reset input
falls, ahead of any clock edge, because each reset synchronizer asserts its
output asynchronously. ``host_req_ready`` falls in this way when either
``hclk_rst_n`` or ``mclk_rst_n`` falls. It is the FIFO's ready register ANDed
with the hclk reset synchronizer's output and with ``mclk_rst_n`` brought onto
hclk by a reset synchronizer of its own. ``axi_bvalid`` and ``axi_rvalid``
fall at the first cclk edge after ``cclk_rst_n`` falls. A transfer offered in
the cycle in which a reset falls may or may not take place. A host header
taken then is treated as the headers already in the FIFO, a tier request is
dropped by the memory controller's own reset, and an AXI transaction is lost.
The ports return after a reset input rises, with the other resets high, as
given in the following table.

==============  ==================================================================
Reset           Ports after release
==============  ==================================================================
``mclk_rst_n``  ``rsp_ready`` high within 3 mclk edges, ``host_req_ready`` low
                for at least 256 mclk cycles while the cache is initialised and
                high within 300 mclk cycles
``hclk_rst_n``  ``host_req_ready`` high within 16 hclk cycles
``cclk_rst_n``  AXI ready signals high within 4 cclk cycles
==============  ==================================================================

A reset also ends the work behind its ports. The outcome of each reset is
given in the following table.

==============  ====================================================================
Reset           Outcome
==============  ====================================================================
``mclk_rst_n``  Headers in the FIFO and requests not yet accepted by a tier are
                lost, and for each host line the requests that leave are the
                oldest of those accepted. Migrations in flight are lost without a
                completion. Their pages hold part of their newest data in the
                destination frame while the table still names the source, so
                their contents are not defined after the reset. A ``migrate``
                or ``table_write`` whose table write the near tier has not yet
                accepted is also lost without a completion. Queued commands
                and completions are lost, the counters and ``CACHE_ERRORS``
                return to 0 and both ``ERR_STATUS`` bits are cleared.
                ``TABLE_BASE`` and the command registers keep their values.
``hclk_rst_n``  Headers in the FIFO are dropped unless the read side took them
                before it was blocked, so the headers that leave are the oldest
                of those accepted, in order. Headers already taken by the
                engine leave as they would without the reset.
``cclk_rst_n``  Commands not yet taken and completions in the queue are lost.
                While the completion queue is in reset, no command is taken and
                no migration commits. A completion posted in the first 8 mclk
                cycles after ``cclk_rst_n`` falls can be lost, and every later
                one is kept. ``TABLE_BASE`` keeps its value, and table
                fetches go on using it. Both ``ERR_STATUS`` bits are cleared,
                and the counters and ``CACHE_ERRORS`` keep their counts and go
                on counting.
==============  ====================================================================

Latency and throughput
======================

Without contention a cache hit is presented on its tier port at the sixth
mclk edge after the edge that loads it into the FIFO head register.
Without contention means that the FIFO held nothing before it, that no other
operation is in the pipeline, that its page has no slot and no miss-queue
entry, and that its tier queue and output register are empty. The header
is loaded into the FIFO head by the fifth mclk edge after the hclk edge that
accepted it (hclk at 1.0 GHz). ``req_valid`` therefore rises no later than
the 11th mclk edge after that hclk edge, and with ``req_ready`` high the
transfer takes place at the next mclk edge.

With both tiers' ``req_ready`` high, a warm cache, no migration and a header
always waiting at the FIFO head, the block presents one host request in every
mclk cycle summed over the two tiers, with no bubble. Under the same
conditions a host at 1.0 GHz is accepted at one header in every hclk cycle.

Derivative ``norwood_pme_m64``
==============================

The derivative ``norwood_pme_m64`` has the base part's ports, transfers,
timing, resets and register map, with release 2.1's function and
``MIGRATIONS`` at 64. Everything in this specification holds for it, with the
slot count taken as 64, and its latency and throughput are those given above
at the 4800 grade. No port, register field, command, completion or tier tag
carries a slot index, so only ``CONFIG`` and ``ACTIVE_SLOTS`` show the slot
count. The values that differ from the base part are given in the following
table.

=========================  =====  =====================  =====================
Register or field          Bits   Base part              Derivative
=========================  =====  =====================  =====================
``ID``                     31:0   0x504D_0002 (2.0),     0x504D_0003
                                  0x504D_0003 (2.1)
``CONFIG``                 31:0   0x0010_0810            0x0010_0840
``CONFIG``, MIGRATIONS     7:0    16                     64
``ACTIVE_SLOTS``           6:0    0 to 16                0 to 64
=========================  =====  =====================  =====================

``ACTIVE_SLOTS`` reads 64, with bit 6 alone set, while every slot is taken,
so software must read the whole field. A ``migrate`` waits at the head of the
command queue while all 64 slots are taken, and the commands behind it wait
too. The fields that carry other counts or identifiers keep their widths and
ranges, as given in the following table.

=================================  =====  ============================================
Field                              Bits   Range at 64 slots
=================================  =====  ============================================
``CMD_STATUS``, free entries       3:0    0 to 8, the command queue
``CPL_COUNT``, entries             4:0    0 to 16, the completion queue
``CPL_POP``, status and cookie     18:0   as in the base part, with no slot index
Counters at 0x080 to 0x08C         31:0   wrap at 2^32
``CACHE_ERRORS``, both fields      31:0   saturate at 0xFFFF each
Copy request identifier            15:0   {9'b0, context, line}, context 0 or 1
Table fetch identifier             15:0   {13'b0, sequence}, sequence 0 to 7
=================================  =====  ============================================
